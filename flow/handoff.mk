# HAND-OFF VIEWS
# Each stepping and level: routed database, GDS, abstract, timing models by
# corner, netlist, parasitics and constraints by mode, from its final
# database. The top's views rest on its stepping's tile views. The kit's
# extraction rules have one corner, so one SPEF serves every corner.
HANDOFF ?= build/handoff

.PHONY: handoff handoff-first handoff-second handoff-tile handoff-engine handoff-tile-eco handoff-engine-eco

handoff: handoff-first handoff-second
handoff-first: handoff-tile handoff-engine
handoff-second: handoff-tile-eco handoff-engine-eco

# Arguments: level, ORFS call, final results, folder, constraints overlay.
define handoff_level
	@mkdir -p $(4)
	$(call write_views,$(1),$(2),$(4),constraints/$(1)_func.sdc,$(3)/6_final.odb)
	cp $(3)/6_final.odb $(4)/$(1).odb
	cp $(3)/6_final.gds $(4)/$(1).gds
	cp $(3)/6_final.v $(4)/$(1).v
	cp $(3)/6_final.spef $(4)/$(1).spef
	for mode in func shift; do \
	  $(2) CORNERS=slow LOG_DIR=$(4) RUN_LOG_NAME_STEM=sdc_$$mode FEP_SIGNOFF_SDC=1 FEP_VIEW_DB=$(3)/6_final.odb \
	    FEP_MODE_SDC="constraints/$(1)_$$mode.sdc $(5)" FEP_HANDOFF_SDC=$(4)/$(1)_$$mode.sdc \
	    RUN_SCRIPT=flow/common/handoff_sdc.tcl run >/dev/null || exit 1; \
	done
	rm -f $(4)/$(1)_views.sdc
	ls -l $(4)
endef

handoff-tile: tile-final
	$(call handoff_level,fep_tile,$(TILE_ORFS),$(TILE_RESULTS),$(HANDOFF)/first/fep_tile,)

handoff-engine: engine-repair
	$(call handoff_level,fep_engine,$(ENGINE_ORFS),$(REPAIR_RESULTS),$(HANDOFF)/first/fep_engine,)

handoff-tile-eco: tile-eco
	$(call handoff_level,fep_tile,$(TILE_ORFS) FLOW_VARIANT=eco,$(TILE_ECO_RESULTS),$(HANDOFF)/second/fep_tile,constraints/fep_tile_eco.sdc)
	$(MAKE) --no-print-directory eco-changes ECO_START_DB=$(TILE_RESULTS)/6_final.odb ECO_FINAL_DB=$(TILE_ECO_RESULTS)/6_final.odb \
	  ECO_OUT=$(HANDOFF)/second/fep_tile

handoff-engine-eco: engine-eco
	$(call handoff_level,fep_engine,$(ENGINE_ORFS) TILE_VIEWS=$(TILE_ECO_VIEWS) FLOW_VARIANT=eco,$(ENGINE_ECO_RESULTS),$(HANDOFF)/second/fep_engine,constraints/fep_engine_eco.sdc)
	$(MAKE) --no-print-directory eco-changes ECO_START_DB=$(REPAIR_RESULTS)/6_final.odb ECO_FINAL_DB=$(ENGINE_ECO_RESULTS)/6_final.odb \
	  ECO_OUT=$(HANDOFF)/second/fep_engine
