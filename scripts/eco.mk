# ECO CHECKS
ECO_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
ECO_PLATFORM = $(ECO_FLOW_HOME)/platforms/asap7
ECO_VIEWS ?= $(or $(TILE_VIEWS),build/views)
ECO_WORK ?= build/eco
ECO_FAULT = $(ECO_WORK)/fault
ECO_THREADS ?= 3
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_PYTHON = openroad -python -no_init -no_splash -threads 1

# One database for each level, the tile first. The top's ECO starts from the
# first stepping's repaired top.
ECO_START_DB ?= build/fep_tile/results/asap7/fep_tile/base/6_final.odb \
  build/fep_engine/results/asap7/fep_engine/repair/6_final.odb
ECO_FINAL_DB ?= build/fep_tile/results/asap7/fep_tile/eco/6_final.odb \
  build/fep_engine/results/asap7/fep_engine/eco/6_final.odb
ECO_OUT ?= $(ECO_WORK)/changes

# Transitions of one level, by default the tile's ECO as sign-off exported it.
# Sign-off's parasitics belong to that export, not to the flow's database,
# because it flattens the hierarchy and renames the tree's cells. % in
# ECO_SPEF stands for the corner.
ECO_DB ?= build/signoff/fep_tile-eco/layout/final.odb
ECO_SPEF ?= build/signoff/fep_tile-eco/parasitics/%.spef
ECO_SDC ?= constraints/fep_tile_func.sdc constraints/fep_tile_eco.sdc constraints/fep_tile_eco_slew.sdc
ECO_CONFIG ?= flow/fep_tile/config.mk
ECO_CORNERS ?= SS FF
ECO_SLEW_BAR ?= 130
ECO_ESTIMATE ?=

# Liberty of one corner as the flow reads it. Arguments: configuration, SLOW
# or FAST.
eco_libs = MAKEFLAGS= make -s --no-print-directory -f $(ECO_FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
  WORK_HOME=$(ECO_WORK)/orfs TILE_VIEWS=$(ECO_VIEWS) print-$(2)_LIB_FILES | sed 's/^[A-Z]*_LIB_FILES: //'

# One transition session. Arguments: database, SPEF, constraints, sign-off
# corner, flow corner, bar in ps, configuration.
define eco_slew
CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_SDC="$(3)" CHECK_CORNER=$(4) CHECK_SLEW_BAR_PS=$(6) \
  CHECK_LIBS="$$($(call eco_libs,$(7),$(5)))" \
  CHECK_ESTIMATE=$(ECO_ESTIMATE) CHECK_SET_RC=$(ECO_PLATFORM)/setRC.tcl \
  $(ECO_OPENROAD) scripts/check_data_slew.tcl
endef

.PHONY: eco-changes check-eco-size check-data-slew eco-checks-fault

eco-changes:
	ECO_START_DB="$(ECO_START_DB)" ECO_FINAL_DB="$(ECO_FINAL_DB)" ECO_OUT=$(ECO_OUT) $(ECO_PYTHON) scripts/eco_changes.py

check-eco-size:
	ECO_START_DB="$(ECO_START_DB)" ECO_FINAL_DB="$(ECO_FINAL_DB)" $(ECO_PYTHON) scripts/check_eco_size.py

# Every corner runs, so that all tables print. With ECO_ESTIMATE=1 the wires
# are estimated from the placement and no SPEF is read.
check-data-slew:
	@mkdir -p $(ECO_WORK)
	@status=0; \
	for corner in $(ECO_CORNERS); do \
	  case $$corner in SS) liberty=SLOW ;; FF) liberty=FAST ;; *) echo "DATA SLEW CHECK FAIL: no corner $$corner"; exit 2 ;; esac; \
	  CHECK_FIGURES=$(ECO_WORK)/data_slew_$$corner.txt \
	  $(call eco_slew,$(ECO_DB),$(if $(ECO_ESTIMATE),,$(subst %,$$corner,$(ECO_SPEF))),$(ECO_SDC),$$corner,$${liberty},$(ECO_SLEW_BAR),$(ECO_CONFIG)) \
	    || status=1; \
	done; \
	exit $$status

# FAULTS
# A fault run succeeds only when the check fails on each row that the fault
# plants, and a sound input beside it must pass, so that neither check fails
# whatever it reads.
define eco_expect
	@if $(1) > $(ECO_FAULT)/$(2).log 2>&1; then \
	  cat $(ECO_FAULT)/$(2).log; echo "$(2): the check passed a faulty input"; exit 1; \
	fi; \
	cat $(ECO_FAULT)/$(2).log; \
	for pattern in $(3); do \
	  if ! grep -Eq "$$pattern" $(ECO_FAULT)/$(2).log; then \
	    echo "$(2): the check failed, but not on the planted fault ($$pattern)"; exit 1; \
	  fi; \
	done; \
	echo "$(2): the check failed on the planted fault, as it must"
endef

define eco_sound
	@if $(1) > $(ECO_FAULT)/$(2).log 2>&1; then \
	  cat $(ECO_FAULT)/$(2).log; echo "$(2): the check passed a sound input, as it must"; \
	else \
	  cat $(ECO_FAULT)/$(2).log; echo "$(2): the check failed a sound input"; exit 1; \
	fi
endef

ECO_FAULT_DB = build/fep_tile/results/asap7/fep_tile/base/6_final.odb
ECO_FAULT_SLEW_DB = build/signoff/fep_tile/layout/final.odb
ECO_FAULT_SPEF = build/signoff/fep_tile/parasitics/SS.spef
ECO_FAULT_CONFIG = flow/fep_tile/config.mk

# The size check reads two copies of the first stepping's tile. One has 3.5%
# of cells added, 2.5% moved and one flop among the new cells, and the other
# 1% added and 1% moved with no flop. Both have 20 buffers resized in place,
# one of them also moved, and one buffer removed.
#
# The first stepping was built to 180 ps, and at the slow corner its tile
# misses 130 ps on a few nets. It passes at 180 ps, and a copy of its
# constraints with 500 fF on tile_idle must then fail on that net alone.
eco-checks-fault:
	@mkdir -p $(ECO_FAULT)
	ECO_START_DB=$(ECO_FAULT_DB) FAULT_DB=$(ECO_FAULT)/size.odb $(ECO_PYTHON) scripts/eco_fault.py
	ECO_START_DB=$(ECO_FAULT_DB) FAULT_DB=$(ECO_FAULT)/size_sound.odb FAULT_ADDED_PCT=1 FAULT_MOVED_PCT=1 FAULT_FLOPS=0 \
	  $(ECO_PYTHON) scripts/eco_fault.py
	$(call eco_expect,ECO_START_DB=$(ECO_FAULT_DB) ECO_FINAL_DB=$(ECO_FAULT)/size.odb $(ECO_PYTHON) scripts/check_eco_size.py,eco_size,\
	  '^fep_tile +cells added .* FAIL$$' '^fep_tile +cells moved .* FAIL$$' '^fep_tile +flops added +1 .* FAIL$$')
	$(call eco_sound,ECO_START_DB=$(ECO_FAULT_DB) ECO_FINAL_DB=$(ECO_FAULT)/size_sound.odb $(ECO_PYTHON) scripts/check_eco_size.py,eco_size_sound)
	$(call eco_expect,$(call eco_slew,$(ECO_FAULT_SLEW_DB),$(ECO_FAULT_SPEF),constraints/fep_tile_func.sdc,SS,SLOW,130,$(ECO_FAULT_CONFIG)),data_slew,\
	  '^data nets over the bar +[1-9][0-9]* +0 +FAIL$$')
	$(call eco_sound,$(call eco_slew,$(ECO_FAULT_SLEW_DB),$(ECO_FAULT_SPEF),constraints/fep_tile_func.sdc,SS,SLOW,180,$(ECO_FAULT_CONFIG)),data_slew_sound)
	{ cat constraints/fep_tile_func.sdc; echo 'set_load 500 [get_ports tile_idle]'; } > $(ECO_FAULT)/load.sdc
	$(call eco_expect,$(call eco_slew,$(ECO_FAULT_SLEW_DB),$(ECO_FAULT_SPEF),$(ECO_FAULT)/load.sdc,SS,SLOW,180,$(ECO_FAULT_CONFIG)),data_slew_load,\
	  '^data nets over the bar +1 +0 +FAIL$$' '^ +[0-9.]+  tile_idle  ')

# SECOND STEPPING
# Change lists and size bars of both levels, hold-buffer share, and data-net
# transitions of both levels as sign-off exported them. Every check runs.
ECO_ENGINE_RUN ?= build/signoff/fep_engine-eco

.PHONY: eco-checks
eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	$(MAKE) --no-print-directory check-eco-size || status=1; \
	$(MAKE) --no-print-directory check-hold-share CHECK_TILE_DB=$(word 1,$(ECO_FINAL_DB)) CHECK_ENGINE_DB=$(word 2,$(ECO_FINAL_DB)) \
	  || status=1; \
	$(MAKE) --no-print-directory check-data-slew || status=1; \
	$(MAKE) --no-print-directory check-data-slew ECO_DB=$(ECO_ENGINE_RUN)/layout/final.odb \
	  ECO_SPEF=$(ECO_ENGINE_RUN)/parasitics/%.spef ECO_SDC="constraints/fep_engine_func.sdc constraints/fep_engine_eco.sdc constraints/fep_engine_eco_slew.sdc" \
	  ECO_CONFIG=flow/fep_engine/config.mk ECO_VIEWS=build/views-eco ECO_WORK=$(ECO_WORK)/fep_engine || status=1; \
	exit $$status
