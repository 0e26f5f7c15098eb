# ROUTED-DATABASE ECO
# flow/common/eco.tcl reads a routed database, repairs it against the given
# constraints and routes the changed nets again. It writes 6_1_fill.odb of a
# flow variant of its own, whose final report and GDS are the flow's.
# The stages' settings in this file (the clock-pin bar, the variants' extra
# arguments) are inputs too, so the file is hashed with the scripts.
ECO_SCRIPTS = flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/detours.tcl flow/eco.mk

# Arguments: level, ORFS call, variant results, variant logs, config, start
# database folder, constraints, further inputs.
define eco_stage
	$(call flow_stage,$(1),$(3),$(4),$(5),$(2) FEP_ECO_START=$(abspath $(6)/6_final.odb) \
	  FEP_ECO_SDC='$(7)' RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco,6_final,$(6)/6_final.hash \
	  $(ECO_SCRIPTS) $(7) $(8),run do-6_report do-gds,ECO-END,$(TILE_DONT_USE))
endef

.PHONY: engine-repair tile-eco tile-eco-abstract engine-eco engine-repair-image

# FIRST STEPPING: ROUTE REPAIR OF THE TOP
# Repair after the tree and global routing judges wires by estimate, and the
# routed top missed setup by 10 ps and hold by 9 ps once extracted. The last
# fixes are made on the routed top. Both the repair and the second
# stepping's ECO of the top also read constraints/fep_engine_flat.sdc, which
# holds the top's inputs to the start of the flat port budgets.
REPAIR_RESULTS = $(ENGINE_WORK)/results/asap7/fep_engine/repair
REPAIR_LOGS = $(ENGINE_WORK)/logs/asap7/fep_engine/repair
# A clock pin at 90.7 ps at the slow corner measured 81.7 ps at the typical
# one, so a slow corner bar of 60 ps keeps the typical corner 10% under its
# own 60 ps.
ROUTE_CLOCK_PIN_SLEW = 60

engine-repair: engine-final
	$(call eco_stage,fep_engine,$(ENGINE_ORFS) FLOW_VARIANT=repair FEP_ECO_REPAIR_SDC=constraints/fep_engine_flat.sdc FEP_ECO_CLOCK_PIN_SLEW=$(ROUTE_CLOCK_PIN_SLEW),$(REPAIR_RESULTS),$(REPAIR_LOGS),$(ENGINE_CONFIG),$(ENGINE_RESULTS),constraints/fep_engine_func.sdc,$(TILE_VIEW_FILES) flow/fep_engine/clock_pins.tcl constraints/fep_engine_flat.sdc)

engine-repair-image: engine-repair
	IMAGE_RESOLUTION=0.5 IMAGE_DB=$(REPAIR_RESULTS)/6_final.odb IMAGE_FILE=$(ENGINE_WORK)/fep_engine_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/common/layout_image.tcl

# SECOND STEPPING
# The tile's ECO serves all four copies. The top's ECO starts from the first
# stepping's repaired top and reads the views of the tile's ECO.
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/fep_tile/eco
TILE_ECO_LOGS = $(TILE_WORK)/logs/asap7/fep_tile/eco
TILE_ECO_VIEWS = build/views-eco
TILE_ECO_VIEW_FILES = $(TILE_ECO_VIEWS)/fep_tile.lef $(foreach corner,slow typical fast,$(TILE_ECO_VIEWS)/fep_tile_$(corner).lib)
ECO_DATA_SLEW = 130
ENGINE_ECO_RESULTS = $(ENGINE_WORK)/results/asap7/fep_engine/eco
ENGINE_ECO_LOGS = $(ENGINE_WORK)/logs/asap7/fep_engine/eco

tile-eco: tile-final
	$(call eco_stage,fep_tile,$(TILE_ORFS) FLOW_VARIANT=eco FEP_ECO_DATA_SLEW=$(ECO_DATA_SLEW),$(TILE_ECO_RESULTS),$(TILE_ECO_LOGS),$(TILE_CONFIG),$(TILE_RESULTS),constraints/fep_tile_func.sdc constraints/fep_tile_eco.sdc constraints/fep_tile_eco_slew.sdc)

# The tile's ECO checks the hash of its inputs first, so that a changed input
# reaches the views and the top's ECO, which would otherwise see views newer
# than an ECO database that is no longer current.
tile-eco-abstract: tile-eco
	@$(MAKE) --no-print-directory $(TILE_ECO_VIEW_FILES)

$(TILE_ECO_VIEW_FILES) &: $(TILE_ECO_RESULTS)/6_final.odb constraints/fep_tile_func.sdc flow/common/views.tcl
	$(call write_views,fep_tile,$(TILE_ORFS) FLOW_VARIANT=eco,$(TILE_ECO_VIEWS),constraints/fep_tile_func.sdc,$(TILE_ECO_RESULTS)/6_final.odb)

$(TILE_ECO_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory tile-eco

engine-eco: engine-repair tile-eco-abstract
	$(call eco_stage,fep_engine,$(ENGINE_ORFS) TILE_VIEWS=$(TILE_ECO_VIEWS) FLOW_VARIANT=eco FEP_ECO_REPAIR_SDC=constraints/fep_engine_flat.sdc FEP_ECO_DATA_SLEW=$(ECO_DATA_SLEW),$(ENGINE_ECO_RESULTS),$(ENGINE_ECO_LOGS),$(ENGINE_CONFIG),$(REPAIR_RESULTS),constraints/fep_engine_func.sdc constraints/fep_engine_eco.sdc constraints/fep_engine_eco_slew.sdc,$(TILE_ECO_VIEW_FILES) constraints/fep_engine_flat.sdc)

# FLOW AGAINST SIGN-OFF
# The flow's own timing of a final database, as the ECO reads it, for
# comparison with sign-off's run of the same database.
.PHONY: engine-repair-check tile-eco-check
TIMING_CHECK_WORK = build/timing-check

engine-repair-check:
	@mkdir -p $(TIMING_CHECK_WORK)
	$(ENGINE_ORFS) FLOW_VARIANT=repair FEP_CHECK_DB=$(abspath $(REPAIR_RESULTS)/6_final.odb) FEP_CHECK_DIR=$(abspath $(TIMING_CHECK_WORK)) \
	  FEP_CHECK_SDC=constraints/fep_engine_func.sdc LOG_DIR=$(TIMING_CHECK_WORK) RUN_LOG_NAME_STEM=engine_repair \
	  RUN_SCRIPT=flow/common/timing_check.tcl run > /dev/null
	grep -A16 '^WORST' $(TIMING_CHECK_WORK)/engine_repair.log

tile-eco-check:
	@mkdir -p $(TIMING_CHECK_WORK)
	$(TILE_ORFS) FLOW_VARIANT=eco FEP_CHECK_DB=$(abspath $(TILE_ECO_RESULTS)/6_final.odb) FEP_CHECK_DIR=$(abspath $(TIMING_CHECK_WORK)) \
	  FEP_CHECK_SDC='constraints/fep_tile_func.sdc constraints/fep_tile_eco.sdc constraints/fep_tile_eco_slew.sdc' LOG_DIR=$(TIMING_CHECK_WORK) RUN_LOG_NAME_STEM=tile_eco \
	  RUN_SCRIPT=flow/common/timing_check.tcl run > /dev/null
	grep -A16 '^WORST' $(TIMING_CHECK_WORK)/tile_eco.log
