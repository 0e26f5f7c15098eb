# CELL COUNTS
SIZE_WORK = build/size
SIZE_TILE_SYNTH ?= build/fep_tile/results/asap7/fep_tile/base/1_2_yosys.v
SIZE_TILE_FINAL ?= build/fep_tile/results/asap7/fep_tile/base/6_final.v
SIZE_ENGINE_SYNTH ?= build/fep_engine/results/asap7/fep_engine/base/1_2_yosys.v
SIZE_ENGINE_FINAL ?= build/fep_engine/results/asap7/fep_engine/base/6_final.v

.PHONY: size-table

# The routed netlists carry no taps, fillers or decaps.
size-table:
	@mkdir -p $(SIZE_WORK)
	tclsh scripts/size_table.tcl -tile-synth $(SIZE_TILE_SYNTH) -tile-final $(SIZE_TILE_FINAL) \
	  -engine-synth $(SIZE_ENGINE_SYNTH) -engine-final $(SIZE_ENGINE_FINAL) > $(SIZE_WORK)/size_table.rst
	@cat $(SIZE_WORK)/size_table.rst
