# PROJECT CHECKS
CHECK_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_PLATFORM = $(CHECK_FLOW_HOME)/platforms/asap7
CHECK_VIEWS ?= $(or $(TILE_VIEWS),build/views)
CHECK_WORK = build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 4

CHECK_TILE_DB ?= build/fep_tile/results/asap7/fep_tile/base/6_final.odb
CHECK_ENGINE_DB ?= build/fep_engine/results/asap7/fep_engine/repair/6_final.odb
CHECK_TILE_SPEF ?= $(wildcard $(CHECK_TILE_DB:.odb=.spef))
CHECK_ENGINE_SPEF ?= $(wildcard $(CHECK_ENGINE_DB:.odb=.spef))
CHECK_TILE_REPORT ?= build/signoff/fep_tile/report.json
CHECK_ENGINE_REPORT ?= build/signoff/fep_engine/report.json

# Liberty of one corner as the flow reads it. ORFS prints it from the
# design's configuration, so no file list is kept twice.
check_libs = MAKEFLAGS= make -s --no-print-directory -f $(CHECK_FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
  WORK_HOME=$(CHECK_WORK)/orfs TILE_VIEWS=$(CHECK_VIEWS) print-$(2)_LIB_FILES | sed 's/^[A-Z]*_LIB_FILES: //'

# A fault run succeeds only when the check fails on the row that the fault
# plants. A check that fails for another reason, such as an unreadable
# input, does not count.
define expect_fault
	@if $(1) > $(CHECK_WORK)/fault/$(2).log 2>&1; then \
	  cat $(CHECK_WORK)/fault/$(2).log; echo "$(2) check passed a faulty input"; exit 1; \
	fi; \
	cat $(CHECK_WORK)/fault/$(2).log; \
	if grep -Eq '$(3)' $(CHECK_WORK)/fault/$(2).log; then \
	  echo "$(2) check failed on the planted fault, as it must"; \
	else \
	  echo "$(2) check failed, but not on the planted fault"; exit 1; \
	fi
endef

.PHONY: checks checks-fault check-slvt check-slvt-fault check-outline check-outline-fault \
  check-clock-tree check-clock-tree-fault check-hold-share check-hold-share-fault check-ir-total check-ir-total-fault \
  check-detours check-detours-fault

checks: check-slvt check-outline check-clock-tree check-hold-share check-ir-total check-detours

checks-fault: check-slvt-fault check-outline-fault check-clock-tree-fault check-hold-share-fault check-ir-total-fault \
  check-detours-fault

# SLVT SHARE
check-slvt:
	CHECK_DB="$(CHECK_TILE_DB) $(CHECK_ENGINE_DB)" $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-slvt-fault:
	@mkdir -p $(CHECK_WORK)/fault
	CHECK_DB=$(CHECK_TILE_DB) FAULT_DB=$(CHECK_WORK)/fault/slvt.odb $(CHECK_OPENROAD) scripts/slvt_fault.tcl
	$(call expect_fault,CHECK_DB=$(CHECK_WORK)/fault/slvt.odb $(CHECK_OPENROAD) scripts/check_slvt.tcl,slvt,^fep_tile .* FAIL)

# OUTLINE AND CHANNELS
check-outline:
	CHECK_DB=$(CHECK_ENGINE_DB) $(CHECK_OPENROAD) scripts/check_outline.tcl

check-outline-fault:
	@mkdir -p $(CHECK_WORK)/fault
	CHECK_DB=$(CHECK_ENGINE_DB) FAULT_DB=$(CHECK_WORK)/fault/outline.odb $(CHECK_OPENROAD) scripts/outline_fault.tcl
	$(call expect_fault,CHECK_DB=$(CHECK_WORK)/fault/outline.odb $(CHECK_OPENROAD) scripts/check_outline.tcl,outline,^west channel .* FAIL)

# CLOCK TREE
# The tile runs first at each corner, because the top is judged against the
# tile's own insertion. Every session runs, so that all four tables print.
check-clock-tree:
	@mkdir -p $(CHECK_WORK)/clock
	@rm -f $(CHECK_WORK)/clock/*
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) liberty=SLOW ;; fast) liberty=FAST ;; esac; \
	  CHECK_DB=$(CHECK_TILE_DB) CHECK_SDC=constraints/fep_tile_func.sdc CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$($(call check_libs,flow/fep_tile/config.mk,$${liberty}))" \
	    CHECK_SPEF=$(CHECK_TILE_SPEF) CHECK_SET_RC=$(CHECK_PLATFORM)/setRC.tcl \
	    CHECK_FIGURES=$(CHECK_WORK)/clock/fep_tile_$$corner.txt \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	  CHECK_DB=$(CHECK_ENGINE_DB) CHECK_SDC=constraints/fep_engine_func.sdc CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$($(call check_libs,flow/fep_engine/config.mk,$${liberty}))" \
	    CHECK_SPEF=$(CHECK_ENGINE_SPEF) CHECK_SET_RC=$(CHECK_PLATFORM)/setRC.tcl \
	    CHECK_TILE_FIGURES=$(CHECK_WORK)/clock/fep_tile_$$corner.txt \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

check-clock-tree-fault:
	@mkdir -p $(CHECK_WORK)/fault
	CHECK_DB=$(CHECK_TILE_DB) FAULT_DB=$(CHECK_WORK)/fault/clock_tree.odb $(CHECK_OPENROAD) scripts/clock_tree_fault.tcl
	$(call expect_fault,CHECK_DB=$(CHECK_WORK)/fault/clock_tree.odb CHECK_SDC=constraints/fep_tile_func.sdc CHECK_CORNER=slow \
	  CHECK_LIBS="$$($(call check_libs,flow/fep_tile/config.mk,SLOW))" CHECK_SET_RC=$(CHECK_PLATFORM)/setRC.tcl \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl,clock_tree,unclocked sinks .* FAIL)

# HOLD BUFFER SHARE
check-hold-share:
	CHECK_DB="$(CHECK_TILE_DB) $(CHECK_ENGINE_DB)" $(CHECK_OPENROAD) scripts/check_hold_share.tcl

check-hold-share-fault:
	@mkdir -p $(CHECK_WORK)/fault
	CHECK_DB=$(CHECK_TILE_DB) FAULT_DB=$(CHECK_WORK)/fault/hold_share.odb $(CHECK_OPENROAD) scripts/hold_share_fault.tcl
	$(call expect_fault,CHECK_DB=$(CHECK_WORK)/fault/hold_share.odb $(CHECK_OPENROAD) scripts/check_hold_share.tcl,hold_share,^fep_tile .* FAIL)

# IR DROP OVER BOTH LEVELS
check-ir-total:
	CHECK_TILE_REPORT=$(CHECK_TILE_REPORT) CHECK_ENGINE_REPORT=$(CHECK_ENGINE_REPORT) \
	  $(CHECK_OPENROAD) scripts/check_ir_total.tcl

# Both levels' reports are copied with their drops set to 1.2% and 2.0%, and
# with the ir check open, as a pending miss is reported. The top stays at its
# own limit and the tile goes 0.2 points over, so the total is 3.2%.
check-ir-total-fault:
	@mkdir -p $(CHECK_WORK)/fault
	python3 scripts/ir_total_fault.py $(CHECK_TILE_REPORT) fep_tile 1.2 $(CHECK_WORK)/fault/ir_fep_tile.json
	python3 scripts/ir_total_fault.py $(CHECK_ENGINE_REPORT) fep_engine 2.0 $(CHECK_WORK)/fault/ir_fep_engine.json
	$(call expect_fault,CHECK_TILE_REPORT=$(CHECK_WORK)/fault/ir_fep_tile.json CHECK_ENGINE_REPORT=$(CHECK_WORK)/fault/ir_fep_engine.json \
	  $(CHECK_OPENROAD) scripts/check_ir_total.tcl,ir_total,^worst rail .* FAIL)

# DETOURS
# The routed databases that the flow's own route did not make: the repair's
# and the ECOs'. Their stages stop on a detour; this reads the delivered
# databases again. Every database runs.
CHECK_DETOUR_DB ?= build/fep_tile/results/asap7/fep_tile/eco/6_final.odb $(CHECK_ENGINE_DB) \
  build/fep_engine/results/asap7/fep_engine/eco/6_final.odb

check-detours:
	@mkdir -p $(CHECK_WORK)
	@status=0; n=0; \
	for db in $(CHECK_DETOUR_DB); do \
	  n=$$((n + 1)); \
	  CHECK_DB=$$db CHECK_LENGTHS=$(CHECK_WORK)/wire_length_$$n.csv $(CHECK_OPENROAD) scripts/check_detours.tcl || status=1; \
	done; exit $$status

check-detours-fault:
	@mkdir -p $(CHECK_WORK)/fault
	CHECK_DB=$(CHECK_ENGINE_DB) FAULT_DB=$(CHECK_WORK)/fault/detours.odb $(CHECK_OPENROAD) scripts/detours_fault.tcl
	$(call expect_fault,CHECK_DB=$(CHECK_WORK)/fault/detours.odb CHECK_LENGTHS=$(CHECK_WORK)/fault/wire_length.csv \
	  $(CHECK_OPENROAD) scripts/check_detours.tcl,detours,^FAIL detailed route pair_data\[0\] )
	@grep -q '^FAIL global route pair_data\[0\] ' $(CHECK_WORK)/fault/detours.log || \
	  { echo "detours check missed the planted guide"; exit 1; }
