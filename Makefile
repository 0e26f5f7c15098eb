SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CORES ?= 5
# The top ECO's sign-off in make signoff, beside at most the first
# stepping's sign-off and own scripts.
SIGNOFF_LAST_CORES ?= 9

-include flow/flow.mk
-include flow/engine.mk
-include flow/eco.mk
-include flow/handoff.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/eco.mk
-include scripts/size.mk

TILE_PLACED = build/fep_tile/results/asap7/fep_tile/base/3_place.odb

# FUNCTION
.PHONY: bench bench-tile function function-tile

bench:
	signoff run signoff/fep_engine.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-fep_engine

bench-tile:
	signoff run signoff/fep_tile.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-fep_tile

# Bench, coverage and mutants in one run, so the bench is built once.
function:
	signoff run signoff/fep_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function-fep_engine

function-tile:
	signoff run signoff/fep_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function-fep_tile

# CONSTRAINTS BEFORE ROUTING
.PHONY: early-tile early-engine

early-tile: tile-place
	signoff run signoff/fep_tile.toml --early $(TILE_PLACED) -j $(SIGNOFF_CORES) --out build/signoff/early-fep_tile

early-engine: engine-synth
	signoff run signoff/fep_engine.toml --early $(ENGINE_RESULTS)/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/early-fep_engine

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan check-floorplan-fault

check-floorplan: tile-place
	CHECK_DB=$(TILE_PLACED) CHECK_CONFIG=flow/fep_tile/config.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# The check must fail on a copy with a macro turned and a pin moved.
check-floorplan-fault: tile-place
	@mkdir -p build/check
	CHECK_DB=$(TILE_PLACED) FAULT_DB=build/check/fault.odb \
	  openroad -exit -no_init -threads 1 scripts/floorplan_fault.tcl
	@if CHECK_DB=build/check/fault.odb CHECK_CONFIG=flow/fep_tile/config.mk \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > build/check/fault.log 2>&1; then \
	  echo "floorplan check passed a faulty database"; exit 1; \
	else \
	  grep -E "^FAIL" build/check/fault.log; echo "floorplan check failed on the faulty database, as it must"; \
	fi

# RESET IN FOUR STATES
.PHONY: reset-x reset-x-fault

reset-x:
	bash scripts/reset_x.sh

# Without reset the check must fail.
reset-x-fault:
	@if bash scripts/reset_x.sh +skip_reset > /dev/null; then \
	  echo "reset check passed without reset"; exit 1; \
	else \
	  echo "reset check failed without reset, as it must"; \
	fi

# COVERAGE
.PHONY: coverage coverage-tile

coverage:
	signoff run signoff/fep_engine.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage-fep_engine

coverage-tile:
	signoff run signoff/fep_tile.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage-fep_tile

# SIGN-OFF
# The tile is signed off first, since the top's check of its levels reads the
# tile's run. Each level's run goes to build/signoff/NAME and is recorded in
# runs/signoff.csv.
.PHONY: signoff signoff-tile signoff-engine signoff-tile-eco signoff-engine-eco project-checks

# All four configurations have their figures in runs/signoff.csv, so every
# sign-off runs under the release bars, which compare the figures with that
# record (2%) and fail on any open item. The command writes a record only in
# a run without them: after a change that moves the figures, a level's run
# with SIGNOFF_FIRST=--record or SIGNOFF_SECOND=--record renews its rows.
SIGNOFF_FIRST ?= --release -v
SIGNOFF_SECOND ?= --release -v

signoff-tile: tile-final
	signoff run signoff/fep_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FIRST) > build/signoff-fep_tile.log 2>&1; \
	  status=$$?; tail -3 build/signoff-fep_tile.log; exit $$status

signoff-engine: engine-repair
	signoff run signoff/fep_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FIRST) > build/signoff-fep_engine.log 2>&1; \
	  status=$$?; tail -3 build/signoff-fep_engine.log; exit $$status

signoff-tile-eco: tile-eco
	signoff run signoff/fep_tile_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_SECOND) > build/signoff-fep_tile-eco.log 2>&1; \
	  status=$$?; tail -3 build/signoff-fep_tile-eco.log; exit $$status

signoff-engine-eco: engine-eco
	signoff run signoff/fep_engine_eco.toml -j $(SIGNOFF_LAST_CORES) $(SIGNOFF_SECOND) > build/signoff-fep_engine-eco.log 2>&1; \
	  status=$$?; tail -3 build/signoff-fep_engine-eco.log; exit $$status

# The project's own scripts, with each one's fault run: those of the first
# stepping, which read the first stepping's sign-off runs and the delivered
# databases, then those of the second, which read its sign-off runs. The
# reset check and its fault run build the same simulator, so they run in
# turn: side by side under make signoff's jobs, one ran the other's
# half-written build (run release-4).
.PHONY: project-checks project-checks-first project-checks-second
project-checks:
	@status=0; \
	$(MAKE) --no-print-directory project-checks-first || status=1; \
	$(MAKE) --no-print-directory project-checks-second || status=1; \
	exit $$status

project-checks-first:
	@status=0; \
	$(MAKE) -j 1 -k reset-x reset-x-fault || status=1; \
	$(MAKE) -k scan-shift scan-shift-fault flat-timing flat-timing-fault \
	  flat-timing-scan-en flat-timing-scan-en-fault checks checks-fault || status=1; \
	exit $$status

project-checks-second:
	$(MAKE) -k flat-timing-eco flat-timing-eco-fault flat-timing-scan-en-eco eco-checks eco-checks-fault

# Both steppings of every level from a clean checkout to GDS, the hand-off
# views, the four sign-off runs and the project's own scripts. After the
# tile, each step starts once the steps that it reads have ended: the tile's
# sign-off, ECO and ECO sign-off run in turn beside the top's flow; the top's
# sign-off follows the tile's and runs beside the top's ECO; the top ECO's
# sign-off follows the tile ECO's; the project's own scripts read the
# sign-off runs' reports and parasitics, so the first stepping's run beside
# the top ECO's sign-off and the second stepping's come last. A level's
# sign-off never runs beside another that it reads. The top ECO's sign-off
# is the longest step after the others, and SIGNOFF_LAST_CORES gives it more
# cores than the sign-off runs that share the machine with a flow. Misses do
# not stop the later steps.
# build/signoff-times.txt keeps each step's time and exit, and the target
# fails when a step failed or is missing from it.
signoff:
	@mkdir -p build
	@rm -f build/signoff-times.txt
	@$(MAKE) --no-print-directory timed-tile-final
	-@$(MAKE) --no-print-directory -j 4 signoff-steps
	@$(MAKE) --no-print-directory signoff-status

# STEP STATUS
SIGNOFF_TIMES ?= build/signoff-times.txt

.PHONY: signoff-status signoff-status-fault
signoff-status:
	@python3 scripts/step_status.py $(SIGNOFF_TIMES) tile-final $(SIGNOFF_STEPS)

# The status check must fail on a record with one failed and one missing step.
signoff-status-fault:
	@mkdir -p build/check
	@printf '%s\n' "tile-final: 10 s, exit 0" "engine-repair: 10 s, exit 2" > build/check/signoff-times.txt
	@if python3 scripts/step_status.py build/check/signoff-times.txt tile-final engine-repair signoff-tile; then \
	  echo "step status passed a failed record"; exit 1; \
	else \
	  echo "step status failed on the faulty record, as it must"; \
	fi

SIGNOFF_STEPS = engine-repair signoff-tile tile-eco-abstract signoff-tile-eco signoff-engine engine-eco \
  signoff-engine-eco handoff project-checks-first project-checks-second
.PHONY: signoff-steps $(addprefix step-,$(SIGNOFF_STEPS))
signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))
step-tile-eco-abstract: step-signoff-tile
step-signoff-tile-eco: step-tile-eco-abstract
step-signoff-engine: step-engine-repair step-signoff-tile
step-engine-eco: step-engine-repair step-tile-eco-abstract
step-signoff-engine-eco: step-engine-eco step-signoff-tile-eco
step-handoff: step-engine-eco
step-project-checks-first: step-engine-eco step-signoff-engine
step-project-checks-second: step-project-checks-first step-signoff-engine-eco
$(addprefix step-,$(SIGNOFF_STEPS)):
	-@$(MAKE) --no-print-directory timed-$(patsubst step-%,%,$@)

# The second stepping under the release bars, once its figures are recorded
# in runs/signoff.csv. The top's run reads the tile's, so they run in turn.
.PHONY: release-second
release-second:
	signoff run signoff/fep_tile_eco.toml -j $(SIGNOFF_CORES) --release -v > build/release-fep_tile-eco.log 2>&1; \
	  status=$$?; tail -3 build/release-fep_tile-eco.log; exit $$status
	signoff run signoff/fep_engine_eco.toml -j $(SIGNOFF_CORES) --release -v > build/release-fep_engine-eco.log 2>&1; \
	  status=$$?; tail -3 build/release-fep_engine-eco.log; exit $$status

timed-%:
	@start=$$(date +%s); $(MAKE) --no-print-directory $*; status=$$?; \
	  echo "$*: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a build/signoff-times.txt; exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci ci-flow

ci-flow: tile-place
	$(MAKE) -j 1 early-tile check-floorplan check-floorplan-fault
	$(MAKE) -j 1 early-engine

ci:
	$(MAKE) -j 1 reset-x reset-x-fault signoff-status-fault
	$(MAKE) -j 3 --output-sync=target function function-tile ci-flow

.PHONY: help
help:
	@echo "make ci                checks run on every landing"
	@echo "make function          bench and mutants of fep_engine through signoff"
	@echo "make function-tile     the same for fep_tile, tested where it stands"
	@echo "make tile-place        fep_tile through placement"
	@echo "make engine-place      fep_engine through placement, on the tile's views"
	@echo "make check-floorplan   placed tile against the floorplan and scan targets"
	@echo "make reset-x           four-state check that no control output is unknown after reset"
	@echo "make tile-final        fep_tile to GDS; engine-final the same for the top"
	@echo "make handoff           GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels"
	@echo "make signoff           every level to GDS, then signoff and the project's own checks"
	@echo "make project-checks    the project's own checks and their fault runs, on a finished build"
	@echo "make flat-timing       both levels flat in both modes at SS and FF; flat-timing-eco the second stepping"
	@echo "make flat-timing-scan-en  paths from scan_en by the scan test protocol, flat"
	@echo "make coverage          line and branch coverage of the testbench through signoff"
